# The ECO's last setup round (ROUND=setup_last), on the measured diode round's result. The setup
# rounds repair on the placement estimate, which reads the host's detoured nets up to 0.25 ns
# better than the extraction, so they left run r16's worst setup at +0.036 ns. This round repairs
# on the extraction. Rebuffering, cloning and load splitting stop there on a net whose incremental
# global route misses its pins (RSZ-0074), so the repair only sizes cells up and swaps pins.
source flow/settings.tcl

set edits(setup_last) {
    set_max_transition $eco(max_slew) [current_design]
    estimate_parasitics -placement
    read_spef $::env(SPEF)
    repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 -sequence sizeup,swap
    repair_timing -hold -hold_margin $eco(hold_margin)
}
source flow/eco.tcl

# as in the setup rounds, the round is kept only if setup improves
lassign $before setup_before hold_before
lassign $after setup_after hold_after
if {!$worse && $setup_after < $setup_before} {
    file copy -force $::env(INPUT) $::env(OUTPUT)
    set report [open $reports/eco_${name}_round.txt a]
    puts $report "kept after all: the input, setup worse"
    close $report
}
