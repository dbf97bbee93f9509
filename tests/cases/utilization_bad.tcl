# The core's top tenth taken away, so that the same cells stand on a smaller core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set height [expr {[$core dy] * 9 / 10}]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
