# The top's views read back as a chip reads them: the LEF abstract and the Liberty of one corner
# and mode, under a wrapper that instantiates ftr_top, with that mode's clocks on the wrapper's
# ports
source [file dirname [info script]]/setup.tcl

set corner [env_or CORNER slow]
set mode [env_or SIGNOFF_MODE func]
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE is $mode, and the top's Liberty views are of func and shift"
}
set library [expr {$mode eq "func" ? "ftr_top_$corner" : "ftr_top_${mode}_$corner"}]
set views [env_or VIEWS build/handoff/ftr_top]
set wrapper [env_or WRAPPER build/handoff/check/ftr_top_wrapper.v]
set report [env_or REPORT build/handoff/check/$library.rpt]
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef $views/ftr_top.lef
set liberty $views/$library.lib
set sdc $views/ftr_top_$mode.sdc

need [list $tech_lef $lef $liberty $wrapper]

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# Each mode's constraints name their mode in the first line
foreach sdc_mode {func shift mbist} {
  set file $views/ftr_top_$sdc_mode.sdc
  need [list $file]
  if {![string match "# ftr_top constraints of mode $sdc_mode,*" [lindex [split [read_text $file] \n] 0]]} {
    error "$file does not begin with its mode's header line"
  }
}

strict [list read_lef $tech_lef]
strict [list read_lef $lef]
strict [list read_liberty $liberty]
strict [list read_verilog $wrapper]
strict [list link_design ftr_top_wrapper]

# The constraints' clocks on the wrapper's ports. The chip's clock reaches the block's pin at
# zero here, and the ports take no external delay, so each check reads its arc directly.
set clock_lines [regexp -all -inline -line {^(?:create_clock|set_clock_uncertainty) .*$} [read_text $sdc]]
if {![llength $clock_lines]} {
  error "$sdc creates no clock"
}
foreach line $clock_lines {
  strict $line
}
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {slope_valid slope_last slope_data[*] phase_ready scan_in[*]}]
set_output_delay 0 -clock clk [get_ports {slope_ready phase_valid phase_last phase_data[*] scan_out[*]}]
set_input_delay 0 -clock reg_clk [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay 0 -clock reg_clk [get_ports {reg_ack reg_rdata[*]}]

file mkdir [file dirname $report]
utl::teeFileBegin $report
utl::report "ftr_top views of mode $mode at corner $corner: $lef, $liberty, $sdc (clocks), wrapper $wrapper"

# Pins: the LEF's against the Liberty's, and the supply pins on TopMetal1 at the north edge
set master [[ord::get_db] findMaster ftr_top]
set height [$master getHeight]
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set pins [$mterm getMPins]
    foreach mpin $pins {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box yMax] != $height} {
          error "$name has a shape off TopMetal1 or off the north edge"
        }
      }
    }
    utl::report "$name: [$mterm getSigType], [llength $pins] pins on TopMetal1 at the north edge"
    lappend supplies $name
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
}
if {[lsort $supplies] ne {VDD VSS}} {
  error "the LEF's supply pins are {$supplies}, not VDD and VSS"
}
set lib_pins {}
foreach pin [get_pins u_ftr_top/*] {
  set name [get_property $pin lib_pin_name]
  if {$name in {VDD VSS}} continue
  dict set lib_pins $name [get_property $pin direction]
}
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $lib_pins $name]} {
    error "LEF pin $name is not in the Liberty"
  }
  if {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
    error "$name is [dict get $lef_pins $name] in the LEF and [dict get $lib_pins $name] in the Liberty"
  }
}
foreach name [dict keys $lib_pins] {
  if {![dict exists $lef_pins $name]} {
    error "Liberty pin $name is not in the LEF"
  }
}
utl::report "[dict size $lef_pins] signal pins, the same in LEF and Liberty"

# Clock pins
foreach clock {clk reg_clk tap_tck} {
  set lib_pin [get_lib_pins $library/ftr_top/$clock]
  utl::report [format "%-8s capacitance %.4f pF" $clock [get_property $lib_pin capacitance]]
}

# The clock's insertion as the view gives it, rise and fall
set kind ""
set inside 0
set insertion {}
foreach line [split [read_text $liberty] \n] {
  set line [string trim $line]
  if {$line eq "pin(\"clk\") \{"} {
    set inside 1
  } elseif {$inside && [string match {pin(*} $line]} {
    break
  } elseif {$inside && [regexp {^timing_type : (\S+);} $line -> type]} {
    set kind [expr {$type in {min_clock_tree_path max_clock_tree_path} ? $type : ""}]
  } elseif {$inside && $kind ne "" && [regexp {^values\("([-0-9.]+)"\);} $line -> value]} {
    dict lappend insertion $kind $value
  }
}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![dict exists $insertion $kind]} {
    error "$liberty gives clk no $kind"
  }
  set values [dict get $insertion $kind]
  utl::report [format "clk      %s %.3f to %.3f ns" $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Arcs from clk to the ports that the mode times on it, worst and best over each bus's bits
proc arcs {pattern} {
  set found {}
  foreach pin [get_pins u_ftr_top/$pattern] {
    foreach edge [get_timing_edges -from [get_pins u_ftr_top/clk] -to $pin] {
      foreach property {delay_max_rise delay_max_fall} {
        dict lappend found [$edge role] [get_property $edge $property]
      }
    }
  }
  if {![dict size $found]} {
    error "no arc from clk to $pattern"
  }
  dict for {role values} $found {
    utl::report [format "%-16s %-14s %7.3f to %7.3f ns" $pattern $role \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return [dict keys $found]
}
set clocked_inputs [dict get {
  func {slope_valid slope_last slope_data[*] phase_ready}
  shift {scan_in[*]}
} $mode]
set clocked_outputs [dict get {
  func {slope_ready phase_valid phase_last phase_data[*]}
  shift {scan_out[*]}
} $mode]
foreach pattern $clocked_inputs {
  if {[lsort [arcs $pattern]] ne {hold setup}} {
    error "$pattern lacks a setup or hold arc"
  }
}
foreach pattern $clocked_outputs {
  if {[arcs $pattern] ne {{Reg Clk to Q}}} {
    error "$pattern has no clock-to-output arc alone"
  }
}

# The resets keep their arcs in func and are held in shift, so a view written under the other
# mode's case analysis fails here
foreach {port clock} {rst_n clk reg_rst_n reg_clk tap_trst_n tap_tck} {
  set edges [get_timing_edges -from [get_pins u_ftr_top/$clock] -to [get_pins u_ftr_top/$port]]
  if {$mode eq "func" && ![llength $edges]} {
    error "$port has no arc from $clock in func"
  }
  if {$mode eq "shift" && [llength $edges]} {
    error "$port is held in shift but has an arc from $clock"
  }
}
utl::report "resets: [expr {$mode eq "func" ? "an arc each from their clocks" : "held, without arcs"}]"

report_clock_properties
foreach ports [concat $clocked_inputs {{reg_wdata[*] reg_addr[*]}}] {
  report_checks -from [get_ports $ports] -path_delay min_max -format end -group_path_count 2
}
foreach ports [concat $clocked_outputs {{reg_rdata[*] reg_ack}}] {
  report_checks -to [get_ports $ports] -path_delay min_max -format end -group_path_count 2
}
report_checks -from [get_ports [lindex $clocked_inputs 0]] -path_delay max -format full_clock_expanded
report_checks -to [get_ports [lindex $clocked_outputs 0]] -path_delay max -format full_clock_expanded
utl::teeFileEnd
puts "handoff check $mode $corner: read"
