f88cbd4793d976bb00e0bdfc5cc666395375c567c19b924a5b1003ceca58fcb8  build/percale_enc_fast/final.def
