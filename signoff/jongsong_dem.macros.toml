# MEMORIES OF REVISIONS A AND B
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"   # the kit's LEF with a gate area on each input, made by make
lib = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"   # the kit's view with every data and control input held to 0.2 ns, made by make
model = ["tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

