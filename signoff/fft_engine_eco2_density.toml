# ============================================================================
# fft_engine_eco2_density.toml : symmetric-blanking partition, density rules
# ============================================================================
include = "signoff/fft_engine_eco2.toml"

# The extra rules are left out as at a release, because at two threads they
# take most of an hour and the partition's own sign-off judges them.
[decks]
density     = true
extra_rules = false
