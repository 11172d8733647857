# Codec slice for its timing views: as for layout, without input drivers

set views_without_drivers 1
source [file join [file dirname [info script]] flow.sdc]
