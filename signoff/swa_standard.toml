# The standard block's sources and macro, which its two grades and the compact outline share
design = "design.json"

# The layout used a run-time copy of the SRAM's LEF with an antenna gate area on every input
# pin (flow/platform.py), so antenna checks see the macro's inputs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
