# final outline cut 30 rows below the strip line
set short_die [$final getDieArea]
set short_core [$final getCoreArea]
set cut [expr {30 * 3780}]
$final setDieArea [odb::new_Rect [$short_die xMin] [$short_die yMin] [$short_die xMax] [expr {[$short_die yMax] - $cut}]]
$final setCoreArea [odb::new_Rect [$short_core xMin] [$short_core yMin] [$short_core xMax] [expr {[$short_core yMax] - $cut}]]
