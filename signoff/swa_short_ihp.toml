include = ["signoff/swa_short_ihp.limits.toml", "signoff/swa_ihp_block.toml"]
design = "designs/swa_short_ihp.json"
cells = 36000                  # the specification plans about 36,000 placed cells

# The short-reach derivative's IHP reference: the same sources at 256 words a line
[files]
synth = "build/syn/short_ihp/swa.v"
def = "build/ihp_short/buffered/swa.def"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
