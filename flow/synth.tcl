package require json
yosys -import

set build $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# kit cells and macros as black boxes
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_{L,R}VT_SS_*.lib]]
foreach lib [concat $seq_lib $logic_libs] {
  read_liberty -lib $lib
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# sources in the order of design.json
set channel [open design.json]
set design [::json::json2dict [read $channel]]
close $channel
read_slang --threads 6 --best-effort-hierarchy --top u3a \
  -G BUFFER_LANES=$::env(BUFFER_LANES) {*}[dict get $design files]
hierarchy -check -top u3a

# register arrays and case tables
# They are mapped to flops and logic ahead of the generic passes, so that no
# register is folded into a read port and every register keeps its RTL name.
yosys proc -norom
memory -norom -nordff -nowiden

# generic synthesis, hierarchy kept for the unit report
synth -top u3a -hieropt -run :fine
synth -top u3a -hieropt -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt_clean

# register-bank clock gates
setattr -set u3a_wrapper 1 t:ICGx2_ASAP7_75t_R
# The test enable is tied low here and joined to scan_en once the design is flat.
clockgate -pos ICGx2_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# flops
# Flops are named after their output wires so that they keep their RTL names.
yosys rename -wire -suffix _reg {t:$_*DFF*}
# DFFHQx4 is the only flop with a Q output and has no scan twin.
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_R -dont_use DFFLQx4_ASAP7_75t_R
opt -purge

# logic for delay at the slow corner
# Each unit is mapped against the clock that captures most of its paths. Split
# buffers and the top stay at the CLK_TP period, because crossings get one
# CLK_TP period for setup.
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel

set abc_args [list -constr $constraints]
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend abc_args -dont_use $pattern
}

set unit_delay [dict create \
  u3a_decap 1700 u3a_encap 1700 \
  u3a_hub_tx 3400 u3a_hub_rx 3400 u3a_link_state 3400 u3a_config 3400]
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
set path_delay [dict create]
foreach module $modules {
  lassign [split $module $] type path
  if {[dict exists $unit_delay $type]} {
    dict set path_delay $path [dict get $unit_delay $type]
  }
}
foreach module $modules {
  set delay 820
  dict for {path limit} $path_delay {
    if {[string match "*\$$path" $module] || [string match "*\$$path.*" $module]} {
      set delay $limit
    }
  }
  abc -D $delay {*}$abc_args $module
}
opt_clean -purge

# scan flops
# Every DFFHQN and DFFLQN has a scan twin of the same strength with the same CLK, D and QN.
foreach size {1 2 3} {
  chtype -map DFFHQNx${size}_ASAP7_75t_R SDFHx${size}_ASAP7_75t_R
  chtype -map DFFLQNx${size}_ASAP7_75t_R SDFLx${size}_ASAP7_75t_R
}

# unit report
set area_args [concat {*}[lmap lib [concat $seq_lib $logic_libs] {list -liberty $lib}]]
# stat -top stops with an out-of-range exception on this design, so the
# hierarchy is taken from the top attribute that hierarchy -top has set.
tee -q -o $build/1_synth.stat stat {*}$area_args

# flat netlist
flatten
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# scan enable of every scan flop and register-bank gate
set bank_gates [split [string trim [tee -q -s result.string select -list u3a/t:ICGx2_ASAP7_75t_R u3a/a:u3a_wrapper %d]] "\n"]
set flops [split [string trim [tee -q -s result.string select -list u3a/t:SDFHx* u3a/t:SDFLx*]] "\n"]
yosys cd u3a
foreach path $bank_gates {
  connect -nomap -port [lindex [split $path /] 1] SE scan_en
}
foreach path $flops {
  set cell [lindex [split $path /] 1]
  connect -nomap -port $cell SE scan_en
  connect -nomap -port $cell SI 1'b0
}
yosys cd ..

# The scan inputs get a tie cell of their own until the chains are stitched.
hilomap -singleton -locell TIELOx1_ASAP7_75t_R L

# netlist
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
select -assert-count 8 u3a/t:fakeregfile_128x64
select -assert-count 8 u3a/t:fakeregfile_32x46
tee -q -o $build/1_synth.check check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
