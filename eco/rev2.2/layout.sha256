7ed237e8b6500bb4b53144ce39130a5dd133c54ebac82bc209d1bfec70568c6d  build/rev2.2/final/drava_trg.def
7414d2b201dcced3a5ddf6ea02c407a42a991490fa841ccfa2fea47d8e2bc80c  build/rev2.2/final/drava_trg.gds
