# hand-off views of the outline being signed off, committed from make views-update-VARIANT
[[rebuilt]]
committed = "views/$variant/*.lef"
built = "build/views/$variant/*.lef"

[[rebuilt]]
committed = "views/$variant/*.lib"
built = "build/views/$variant/*.lib"

[[rebuilt]]
committed = "views/$variant/*.sdc"
built = "build/views/$variant/*.sdc"

[[rebuilt]]
committed = "views/$variant/*.v.gz"
built = "build/views/$variant/*.v.gz"
