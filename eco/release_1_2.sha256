8f8e076cbdf21e90a933e8875de21f06a1594c7e8c55fdd2b33296599838373f  build/percale_enc_eco/final.def
