a7207463ef3f9ac7a421e22f58cd130b650a01dd6f4d1ebd993997c8799dadec  build/percale_enc_eco/final.def
