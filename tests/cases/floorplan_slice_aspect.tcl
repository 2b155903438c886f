# The die is stretched to 1.5 times its width in height.
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 3 * [$die dx] / 2}]]
