# ============================================================================
# ses_slice.toml  sign-off configuration of the hardened slice
# ============================================================================

include = "signoff/ses_slice.limits.toml"
design  = "designs/ses_slice.json"
patience = 2

[[macro]]
name = "fakeram_256x64"
