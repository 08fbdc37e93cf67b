# usage: DB=build/final/quartzite_puc.odb openroad -no_init -exit scripts/spare_power.tcl
# Power of the spare cells and their ties at TT, against the whole block,
# both with the SDC's clock and default switching activity

proc fail {message} {
  puts "FAIL spare_power: $message"
  exit 1
}

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} { fail "DB is not set or not readable" }
source flow/config.tcl
set_thread_count 2
foreach lib [list {*}[cell_libs TT {LVT}] $macro_lib] {
  if {[catch {read_liberty $lib} message]} { fail $message }
}
if {[catch {read_db $::env(DB)} message]} { fail $message }
read_sdc constraints/func.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Spares and the tie cells of their groups
set spares [get_cells -filter "ref_name !~ TIE*" spare_*]
if {![llength $spares]} { fail "no spare cell in $::env(DB)" }
set spare_nets [get_nets -of_objects [get_pins -of_objects $spares -filter "direction == input"]]
set spare_ties [get_cells -filter "ref_name =~ TIE*" [get_cells -of_objects [get_pins -of_objects $spare_nets -filter "direction == output"]]]
report_power

# Sum of the per-instance totals, in W
sta::redirect_string_begin
report_power -instances [concat $spares $spare_ties]
set table [sta::redirect_string_end]
set spare_total 0.0
set rows 0
foreach line [split $table "\n"] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+\S+$} $line -> internal switching leakage total]} {
    set spare_total [expr {$spare_total + $total}]
    incr rows
  }
}
if {$rows != [llength $spares] + [llength $spare_ties]} {
  fail "read $rows rows of power for [expr {[llength $spares] + [llength $spare_ties]}] cells"
}
puts [format "spare cells %d and their tie cells %d: %.1f uW at TT, default activity" \
  [llength $spares] [llength $spare_ties] [expr {$spare_total * 1e6}]]
