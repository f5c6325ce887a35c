6fc1296a4d2df17a34e32abb185547660d518584db3504d9e1e8c9902d555f5d  build/percale_enc_fast_eco/final.def
