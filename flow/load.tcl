# Views and settings shared by every OpenROAD stage
source flow/config.tcl
source flow/regions.tcl
source flow/mirror.tcl
set_thread_count $thread_count

# The kit's views disagree on a few arcs between corners (STA-1111) and
# carry timing groups on outputs (STA-1212). Both are known and harmless,
# and they would bury the flow's own warnings.
suppress_message STA 1111
suppress_message STA 1212

# Cell Liberty comes first, so the session's units are ps and fF.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $macro_lib
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $macro_lib

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
