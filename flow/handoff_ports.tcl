# Worst slack of each port group, setup and hold

set port_groups {
  west_in  from {in_valid in_data[*]}
  east_in  from {out_credit}
  scan_in  from {scan_in[*]}
  west_out to   {in_credit}
  east_out to   {out_valid out_data[*]}
  scan_out to   {scan_out[*]}
}

proc port_slacks {} {
  global port_groups
  set slacks {}
  foreach {group side names} $port_groups {
    foreach {check path_delay} {setup max hold min} {
      set worst none
      foreach path [find_timing_paths -$side [get_ports $names] -path_delay $path_delay \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks $group $check $worst
    }
  }
  return $slacks
}

proc write_port_slacks {file_name slacks} {
  set file [open $file_name w]
  dict for {group checks} $slacks {
    dict for {check slack} $checks {
      if {$slack ne "none"} {
        set slack [format %.2f $slack]
      }
      puts $file [format "%-9s %-5s %s" $group $check $slack]
    }
  }
  close $file
}

proc read_port_slacks {file_name} {
  set slacks {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3} {
      error "$file_name: unparsed line '$line'"
    }
    dict set slacks {*}$line
  }
  close $file
  return $slacks
}
