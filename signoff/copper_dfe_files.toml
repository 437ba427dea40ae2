# the files of the level: the synthesized netlist and the final layout of the level's own flow
[vars]
build = "build"

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"
