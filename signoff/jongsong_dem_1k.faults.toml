# OWN CHECKS ON BAD INPUTS

# BANK WRAPPER
[[fault]]
name = "bank_half_select_inverted"
patch = "tests/faults/bank_half_select_inverted.patch"
command = "make bank-test"
says = "BANK TEST FAIL traces differ at cycle"
