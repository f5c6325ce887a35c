9520433afbadd4cb626b8e0d21c9339d84cd2dda559687bd00b2619cb182a502  build/percale_enc_fast_eco/final.def
