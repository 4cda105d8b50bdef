# Taranaki-TBUF sign-off, 100 MHz grade of the same build

include = ["signoff/tbuf100.limits.toml", "signoff/tbuf_common.toml"]

[vars]
grade = "100"
design = "designs/tbuf100.json"

# Decks as at 85 MHz: the GDS is the same, and signoff/tbuf_extra.toml
# judges the extra rules once for both grades
[decks]
density = true
extra_rules = false
