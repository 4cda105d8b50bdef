# Taranaki-TBUF extra DRC rules
# Run as: signoff run signoff/tbuf_extra.toml --only drc --out DIR

include = ["signoff/tbuf.limits.toml", "signoff/tbuf_common.toml"]
name = "tbuf"

[vars]
grade = "85"
design = "design.json"

[decks]
density = true
extra_rules = true
