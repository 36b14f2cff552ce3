# The base's locked limits give the kind, kit and size. goulburn_fmt.common.toml
# is left out, because its [decks] would clash with the one below.
include = ["signoff/goulburn_fmt.limits.toml"]
design = "design.json"
name = "goulburn_fmt_extra_drc-$variant"

# Two of the extra rule sets ran past 75 minutes on this die, so every
# tool's time-out is stretched.
patience = 8

# A flow work area and its variant; -D flow=DIR -D variant=g128 judges another.
[vars]
flow = "build/flow"
variant = "base"

[files]
odb = "$flow/results/ihp-sg13g2/goulburn_fmt/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/goulburn_fmt/$variant/6_final.gds"

# DRC
# The main deck and the kit's extra rule sets, which the level's own sign-off
# leaves out over 10,000 cells
[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
