# ============================================================================
# range_top_eco2_density.toml : symmetric-blanking top, density rules
# ============================================================================
include = "signoff/range_top_eco2.toml"

# The extra rules are left out as at a release, because the top's own
# sign-off judges them.
[decks]
density     = true
extra_rules = false
