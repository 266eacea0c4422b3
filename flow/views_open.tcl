source flow/open.tcl

set views $env(VIEWS_DIR)

proc read_corner_libraries {corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# one corner, or several for the constraints, each with its own parasitics
proc open_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_libraries $corner
  }
  read_db $::env(VIEWS_DATABASE)
  foreach corner $corners {
    read_block_spef $corner $::views/rake_$corner.spef
  }
  set ::clock_tree_built 1
}
