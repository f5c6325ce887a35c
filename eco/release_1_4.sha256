c8857a9da38885e140cbc0297838b7421778355dedb2bb3ac56a7118301acd15  build/percale_enc_fast_eco/final.def
