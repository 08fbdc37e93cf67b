# Copy of a timing model without the arcs of one type on one pin
lassign $argv source_name target_name pin_name arc_type
if {[llength $argv] != 4} {
  puts "usage: tclsh scripts/model_drop_arc.tcl SOURCE.lib TARGET.lib PIN TIMING_TYPE"
  exit 1
}

set source [open $source_name]
set target [open $target_name w]
set pin ""
set group {}
set depth 0
set dropped 0
while {[gets $source line] >= 0} {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {![llength $group] && $pin eq $pin_name && [regexp {^\s*timing\(\) \{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {[llength $group]} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {[lsearch -regexp $group "timing_type : $arc_type;"] >= 0} {
        incr dropped
      } else {
        puts $target [join $group \n]
      }
      set group {}
    }
    continue
  }
  puts $target $line
}
close $source
close $target
if {!$dropped} {
  puts "no $arc_type arc on $pin_name in $source_name"
  exit 1
}
puts "$target_name: $dropped $arc_type arc of $pin_name dropped from $source_name"
