# Release 1.5 with the SRAMs' counted access power, for the static IR drop
include = "signoff/percale_enc_fast_lp.toml"

# Sign-off prices an SRAM access from each enable's separate duty, which undercounts it, so every instance
# gets the largest difference between its counted power and sign-off's own over the eight, as for release 1.3
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.22
