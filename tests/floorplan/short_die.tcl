# Bad input for check-floorplan: the placed database with its die cut to 1.96:1 (make check-negative).
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# The die loses height down to 1.96:1, as a die with equal margins on a 2:1 core would have.
set die [$block getDieArea]
set height [expr {int(round([$die dx] * 1.96 / 270.0)) * 270}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
puts "die now [$die dx] x $height dbu"
write_db $::env(STAGE_OUT)
