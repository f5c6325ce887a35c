bbf7983786e1225cd2a0f031a3ff1f06012782f73281200fe4006e622c9c9a91  build/percale_enc/final.def
