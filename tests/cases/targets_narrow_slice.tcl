# Copy of the slice floorplan with its core cut to four fifths of the width (openroad)
read_db $::env(SHAPE_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [expr {[$core dx] * 4 / 5}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]]
write_db $::env(SHAPE_COPY)
