# Power of a stage's database at the typical corner (or CORNER), for judging a change before
# routing.
# LEVEL, STAGE (or DB), ACTIVITY: a file of "set ::so::activity(PIN) {RATE DUTY}" lines, as
# the sign-off run's activity annotation has them, applied to every pin it names outside the
# clock network; the clock network and any pin it doesn't name take the propagated activity.
# SPEF is read when given, else the wires are estimated from placement or global routing.
# Pins are matched by name, so the activity serves only the netlist that it was taken on: a new
# synthesis renames the unnamed cells and the estimate is then meaningless.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "ftr_part"}]
source [file dirname [info script]]/$level/setup.tcl
set corners [list [env_or CORNER typ]]
read_db [env_or DB $build_dir/[env_or STAGE place].odb]
load_libraries $corners
read_constraints
set_propagated_clock [all_clocks]

if {[env_or SPEF ""] ne ""} {
  read_spef $::env(SPEF)
} elseif {[env_or GRT 0]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Clock-network pins keep the activity that the clocks propagate
proc clock_network_pin {name} {
  return [regexp {^(clkbuf|clkload|clock_|delaybuf|.*_clock_buffer|.*_clock_delay)} $name]
}

set annotated 0
set skipped 0
if {[env_or ACTIVITY ""] ne ""} {
  namespace eval ::so {}
  source $::env(ACTIVITY)
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} continue
    if {[clock_network_pin $name]} {
      incr skipped
      continue
    }
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  }
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists ::so::activity($name)] && [get_property $port direction] eq "input"} {
      sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
  }
}
puts "activity: $annotated pins annotated, $skipped clock-network pins left to propagation"

report_power
