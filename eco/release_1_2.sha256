cf4a1fdfd79d9828890bdc2a4777273b2471319cf6a99fec8e0573a73134832a  build/percale_enc_eco/final.def
