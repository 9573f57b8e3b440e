include = ["signoff/cinnabar.limits.toml", "signoff/cinnabar.common.toml"]

[vars]
build = "build/cinnabar"

[files]
synth = "$build/synth/cinnabar.v"
def = "$build/final/cinnabar.def"
gds = "$build/final/cinnabar.gds"
