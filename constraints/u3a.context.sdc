# names at the level above
# u3a names the block's instance, transport_clock the clock on its clk_tp pin
# and hub_clock the hub's own divide-by-4 clock or clocks. They are set before
# this file is read.
foreach {name value} {u3a u3a transport_clock CLK_TP hub_clock HUB_LL} {
  if {![info exists $name]} {
    set $name $value
  }
}

# functional mode
# scan_mode selects clk_tp at the root, and scan_en holds every scan flop on
# its functional input. The model is written with both at 0.
set_case_analysis 0 [get_pins $u3a/scan_mode]
set_case_analysis 0 [get_pins $u3a/scan_en]

# hub and sideband
# Their registers inside are on CLK_LL, which rises at every fourth clk_tp
# edge, at the edges that div_sync aligns with the hub's own divide-by-4. The
# model holds their arcs on clk_tp, so a transfer is given four clk_tp periods
# for setup and is held against the edge that both clocks share.
set hub_inputs [get_pins -filter "direction == input" [list $u3a/hub_* $u3a/sb_*]]
set hub_outputs [get_pins -filter "direction == output" [list $u3a/hub_* $u3a/sb_*]]
set_multicycle_path -setup -end 4 -from [get_clocks $hub_clock] -to $hub_inputs
set_multicycle_path -hold -end 3 -from [get_clocks $hub_clock] -to $hub_inputs
set_multicycle_path -setup -start 4 -through $hub_outputs -to [get_clocks $hub_clock]
set_multicycle_path -hold -start 3 -through $hub_outputs -to [get_clocks $hub_clock]
# The capturing clock inside is CLK_LL, whose setup uncertainty is 107 ps, not
# the 27 ps of clk_tp.
set_clock_uncertainty -setup 107 -from [get_clocks $hub_clock] -to [get_clocks $transport_clock]

# divider sync
# div_sync is captured on the free-running CLK_TP branch, a single-cycle
# clk_tp path that needs no exception. The hub drives it high in the clk_tp
# cycle before a rising edge of its own divide-by-4, which fixes the phase
# that the relation above assumes.

# derates
# The model's clock-to-output arcs are nominal and take the level above's 5%
# derates like any cell. Its setup and hold arcs already hold the block's
# derates, so no check derate is set on it.

# resets
# The reset pins are asynchronous and carry no arc in the model, so they take
# no constraint here. The block bounds its own wires to the synchronizers.
