# Strip outline shared by the top and the partitions
set row_height 3.78
set site_width 0.48

proc sites {count} { return [expr {round($count * $::site_width * 1000) / 1000.0}] }
proc rows {count} { return [expr {round($count * $::row_height * 1000) / 1000.0}] }
proc microns {value} { return [expr {round($value * 1000) / 1000.0}] }

# Die: a 4:1 strip a whole number of rows high, fixed at RTL freeze. The partition is as
# narrow as its two banks and their keep-outs allow (843.36 um), and 289 rows high, the whole
# number of rows at which its placed cells come nearest to 52% of its area outside the banks;
# 15 rows of north margin above it give 304 rows.
set die_rows 304
set north_margin_rows 15
set die_height [rows $die_rows]
set die_width [sites [expr {round(4 * $die_height / $site_width)}]]

# Columns from west to east: margin, P0, P1, T, P2, P3
set west_margin [sites 63]
set channel_width [sites 73]
set part_width [sites 1757]
set part_height [rows [expr {$die_rows - $north_margin_rows}]]
set part_y 0.0
set t_width [microns [expr {$die_width - $west_margin - 4 * $part_width - 4 * $channel_width}]]

set part_x(0) $west_margin
set part_x(1) [microns [expr {$part_x(0) + $part_width + $channel_width}]]
set t_x [microns [expr {$part_x(1) + $part_width + $channel_width}]]
set part_x(2) [microns [expr {$t_x + $t_width + $channel_width}]]
set part_x(3) [microns [expr {$part_x(2) + $part_width + $channel_width}]]

# Core inset, so that no shape reaches outside the outline (specification, section "Core
# inset"): one site at the sides for the cells' wells and implants, and one row at the south
# and north edges for the via stacks on the edge rails. The rows keep the outline's grid.
set core_side [sites 1]
set core_end [rows 1]
