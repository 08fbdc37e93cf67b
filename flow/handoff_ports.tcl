# Worst setup and hold slack of every port, one line a port and check

# Link ports are listed by group in the integration notes. The scan ports,
# scan_en and rst_n stand alone.
set port_groups {
  west_in  {in_valid in_data}
  east_in  {out_credit}
  west_out {in_credit}
  east_out {out_valid out_data}
}

proc port_group {name} {
  global port_groups
  regsub {\[[0-9]+\]$} $name {} base
  foreach {group names} $port_groups {
    if {$base in $names} {
      return $group
    }
  }
  return $name
}

proc port_slacks {} {
  set slacks {}
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set ports {}
  foreach port [get_ports -quiet *] {
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    if {$name in $clock_ports} continue
    if {$direction eq "input"} {
      set side from
    } elseif {$direction eq "output"} {
      set side to
    } else {
      continue
    }
    foreach {check path_delay} {setup max hold min} {
      set worst none
      foreach path [find_timing_paths -$side $port -path_delay $path_delay \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks $name $check $worst
    }
  }
  return $slacks
}

proc write_port_slacks {file_name slacks} {
  set file [open $file_name w]
  dict for {port checks} $slacks {
    dict for {check slack} $checks {
      if {$slack ne "none"} {
        set slack [format %.2f $slack]
      }
      puts $file [format "%-14s %-5s %s" $port $check $slack]
    }
  }
  close $file
}

proc read_port_slacks {file_name} {
  set slacks {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3 || [lindex $line 1] ni {setup hold}} {
      error "$file_name: unparsed line '$line'"
    }
    dict set slacks {*}$line
  }
  close $file
  if {![dict size $slacks]} {
    error "$file_name: no port slacks"
  }
  return $slacks
}
