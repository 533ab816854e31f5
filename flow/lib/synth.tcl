yosys -import

set top $::env(DESIGN)
set output $::env(SYNTH_OUTPUT)
set cell_libs $::env(SYNTH_CELL_LIBS)
set period $::env(CLOCK_PERIOD)

# CELLS AND BLACK BOXES
foreach lib [concat $cell_libs $::env(SYNTH_MACRO_LIBS)] {
  read_liberty -lib $lib
}

# RTL
foreach file $::env(SYNTH_FILES) {
  read_verilog -defer $file
}
hierarchy -check -top $top

# A level above the partitions keeps them as black boxes.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    blackbox $module
  }
}

# GENERIC
synth -top $top -flatten -run begin:fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# INFERRED CLOCK GATES
# The gates that clockgate adds get their test enable from test_mode here, the
# same way as the clock_gate instances of the RTL.
if {$::env(SYNTH_CLOCK_GATING)} {
  set before [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L]
  clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_GATE_MIN_FLOPS)
  foreach cell [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L] {
    if {$cell ni $before} {
      connect -port [lindex [split $cell /] end] SE test_mode
    }
  }
}

# REGISTER NAMES
# Flops are named after the register they hold, so the equivalence check pairs
# them with the RTL.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# MAPPING
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use
opt -fast

set constraints [file rootname $output].abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle
abc -D $period -constr $constraints {*}$liberty_args {*}$dont_use

# CLEANUP
setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
opt_clean -purge
check
tee -o [file rootname $output].stat.txt stat {*}$liberty_args
write_verilog -noexpr -nohex -nodec -noattr $output
