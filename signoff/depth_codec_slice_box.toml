# The slice at the top before its layout has views: a box with its RTL's ports and no arcs
[[macro]]
name = "codec_slice"
