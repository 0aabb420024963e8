[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"
