# ============================================================================
# range_top_density.toml : top-level DRC with the kit's density rules
# ============================================================================
include = "signoff/range_top.toml"

# The extra rules are left out as at a release, because the top's own
# sign-off judges them.
[decks]
density     = true
extra_rules = false
