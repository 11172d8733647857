# The hardened slice at the top, by the views of its layout
[[macro]]
name = "codec_slice"
lef = "build/codec_slice/codec_slice.lef"
gds = "build/codec_slice/codec_slice.gds"
lib = { slow = "build/codec_slice/codec_slice_slow.lib", typical = "build/codec_slice/codec_slice_typical.lib", fast = "build/codec_slice/codec_slice_fast.lib" }
