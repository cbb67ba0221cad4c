set_thread_count 6

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

# slow corner, LVT and RVT
# The kit's Liberty has timing groups on output pins, which are ignored.
suppress_message STA 1212
foreach lib [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_SS_*.lib]] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# constraints
# Any warning while the SDC is read, such as a name that matches nothing, stops the stage.
proc read_constraints {file} {
  tee -variable messages [list read_sdc $file]
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
  if {[llength $warnings]} {
    error "$file: [join $warnings {; }]"
  }
}
