# names at the level above
# u3a names the block's instance. It is set before this file is read.
if {![info exists u3a]} {
  set u3a u3a
}

# shift mode
# scan_mode selects scan_clk at the root, opens every root and macro clock
# gate and bypasses the reset synchronizers. The shift model is written with
# it at 1, and with scan_en free, so that the model times scan_en against
# scan_clk as it times the chain inputs.
set_case_analysis 1 [get_pins $u3a/scan_mode]

# functional pins and resets
# The tester holds them steady while the chains shift. The shift model has no
# arcs on them, so they take no constraint here.
