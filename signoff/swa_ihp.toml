include = ["signoff/swa_ihp.limits.toml", "signoff/swa_ihp_block.toml"]
design = "designs/swa_ihp.json"
cells = 36000                  # the specification plans about 36,000 placed cells

[files]
synth = "build/syn/ihp/swa.v"
def = "build/ihp/buffered/swa.def"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
