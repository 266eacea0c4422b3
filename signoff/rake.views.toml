# hand-off views of the base outline, committed from make views-update-base
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/views/base/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/views/base/*.lib"

[[rebuilt]]
committed = "views/base/*.sdc"
built = "build/views/base/*.sdc"

[[rebuilt]]
committed = "views/base/*.v.gz"
built = "build/views/base/*.v.gz"

# final outline
[[rebuilt]]
committed = "views/final/*.lef"
built = "build/views/final/*.lef"

[[rebuilt]]
committed = "views/final/*.lib"
built = "build/views/final/*.lib"

[[rebuilt]]
committed = "views/final/*.sdc"
built = "build/views/final/*.sdc"

[[rebuilt]]
committed = "views/final/*.v.gz"
built = "build/views/final/*.v.gz"
