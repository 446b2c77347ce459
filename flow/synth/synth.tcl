# Yosys synthesis of one level; settings arrive from make in the environment
yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $out_dir $report_dir

# Cells and macros as black boxes
set std_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -overwrite -setattr liberty_cell -lib $std_lib
foreach macro $::env(MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib $sram_lib/${macro}_slow_1p08V_125C.lib
}

# Elaboration
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions -j $::env(THREADS)]
foreach {name value} [split $::env(PARAMETERS) " ="] {
  lappend slang_args -G $name=$value
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SOURCES)
setattr -unset init
hierarchy -check -top $design

# Generic synthesis, flat below the level's own black boxes. With KEEP_REGISTERS = 1 the steps
# of Yosys's synth script run one by one, with every opt told to keep flops of undefined initial
# value apart (-keepdc), without FSM recoding and without ROMs from case statements (whose
# output registers would go into the ROM's read port): equal registers then stay separate and keep
# their RTL names, so that a register-by-register comparison with the RTL finds a partner for
# each. The top's first sign-off runs found the weight banks' and the mask store's write
# registers, the partitions' MBIST starts and the sequencer's state merged or recoded.
set keep_registers [expr {[info exists ::env(KEEP_REGISTERS)] && $::env(KEEP_REGISTERS) eq "1"}]
if {$keep_registers} {
  yosys hierarchy -check -top $design
  yosys proc -norom
  yosys check
  yosys flatten
  yosys opt_expr
  yosys opt_clean
  yosys check
  yosys opt -nodffe -nosdff -keepdc
  yosys opt -keepdc
  yosys wreduce
  yosys peepopt
  yosys opt_clean
  yosys alumacc
  yosys share
  yosys opt -keepdc
  yosys memory -nomap
  yosys opt_clean
  yosys opt -fast -full -keepdc
  yosys memory_map
  yosys opt -full -keepdc
  # LCU_MAP names a parallel-prefix carry unit of Yosys's (kogge-stone, sklansky or
  # han-carlson) in place of the ripple carry of the generic map
  if {[info exists ::env(LCU_MAP)] && $::env(LCU_MAP) ne ""} {
    yosys techmap -map +/techmap.v -map +/choices/$::env(LCU_MAP).v
  } else {
    yosys techmap
  }
  yosys opt -fast -keepdc
  yosys abc
  yosys opt -fast -keepdc
  yosys hierarchy -check
  yosys check
  yosys opt -purge -keepdc
} else {
  synth -flatten -top $design -run :fine
  synth -top $design -run fine:check
  opt -purge
}

# Latches and flops; scan flops are kept back for scan_replace
techmap -map $platform/cells_latch.v
set dont_use {sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
# With KEEP_REGISTERS, flops take their register names before mapping: a flop that resets to
# one is mapped as a reset-to-zero flop between inverters, whose output then has no name
if {$keep_registers} {
  yosys rename -wire -suffix _reg {t:$_*DFF*}
}
dfflibmap -liberty $std_lib {*}$dont_use_args
if {$keep_registers} {
  opt -keepdc
} else {
  opt
}
setundef -zero

# Flops keep their register names, which the scan exclusions match
yosys rename -wire -suffix _reg t:sg13g2_*

# Mapping for delay with ABC's area script, buffers removed again at the floorplan
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -script $::env(FLOW_DIR)/synth/abc.script -liberty $std_lib {*}$dont_use_args \
  -constr $out_dir/abc.constr -D $::env(PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# A black box is hardened with its defaults, so its instances carry no parameters
foreach module $::env(BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\(\S+)} $cells]] {
    if {![string match parameter* $name]} {
      setparam -unset $name t:$module
    }
  }
}

# Reports and netlist
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $std_lib
tee -q -o $report_dir/synth_stat.json stat -json -liberty $std_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
