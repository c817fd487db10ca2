# Paignton-RVC sign-off

include = "signoff/rvc.block.toml"
design = "design.json"

# the flow's results; -D stage=3_place judges a placed trial, -D variant=NAME another flow variant
[vars]
stage = "6_final"
variant = "base"

[files]
synth = "build/flow/results/asap7/rvc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/rvc/$variant/$stage.odb"
gds = "build/flow/results/asap7/rvc/$variant/6_final.gds"
