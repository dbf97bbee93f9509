# The core a tenth taller, so that the same cells stand on a larger core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set height [expr {[$core dy] * 11 / 10}]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
