# Compact derivative SRAM placement

# Place every SRAM as in release 1.1, with this outline's channel width
source [file join [file dirname [info script]] macro_place.tcl]

# Stand the QP-state SRAM on one hold-buffer column, one pair gap above it. It is as wide as a column, so its
# keep-out joins the column's and no band of rows is cut off above the hold buffer.
set column $::env(QP_STATE_COLUMN)
if {![dict exists $pairs $column]} {
  error "QP_STATE_COLUMN $column: the hold buffer has columns [dict keys $pairs]"
}
set high [dict get $pairs $column high]
set column_top [expr {[[$high getBBox] yMax] / double($dbu)}]
set inst [lindex $qp_state 0]
$inst setPlacementStatus PLACED
place_sram $inst [expr {[[$high getBBox] xMin] / double($dbu)}] [snap_up [expr {$column_top + $pair_gap}] 0.048]
