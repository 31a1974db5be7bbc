# OWN CHECKS ON BAD INPUTS

# BANK WRAPPER
[[fault]]
name = "bank_half_select_inverted"
patch = "tests/faults/bank_half_select_inverted.patch"
command = "make bank-test"
says = "BANK TEST FAIL traces differ at cycle"

# MACRO CLOCK GATES
# A low macro gate that ignores the half clocks its macro on accesses of the
# high one. The gate check runs on the synthesized netlist, which exists
# before the layout, since the fault lies in the RTL.
[[fault]]
name = "macro_gate_without_half"
patch = "tests/faults/macro_gate_without_half.patch"
fails = "bench"

[[fault]]
name = "macro_gate_without_half_gate_check"
patch = "tests/faults/macro_gate_without_half.patch"
command = "make REVISION=1K gate-check GATE_CHECK_NETLIST=build/synth_1k/jongsong_dem.v"
says = "SRAM clock edges missing or not allowed"
needs = ["build/synth_1k/jongsong_dem.v"]
