include = "signoff/dhub.limits.toml"
design = "design.json"
patience = 4

# The kit's extra rule decks on a release's merged GDS: signoff run ... --only drc -D variant=NAME.
# The release configurations leave them out, as a release of this size does.
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/dhub/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dhub/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dhub/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[decks]
extra_rules = true
