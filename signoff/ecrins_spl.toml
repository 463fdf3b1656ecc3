include = ["signoff/ecrins_spl.limits.toml", "signoff/ecrins_spl.common.toml"]
design = "designs/ecrins_spl.json"

[files]
synth = "build/ecrins_spl/synth/ecrins_spl.v"
def = "build/ecrins_spl/final/ecrins_spl.def"
gds = "build/ecrins_spl/final/ecrins_spl.gds"
