04087fb9491ee759654c1d16bafd54acf99f972d5bc9bd6300db4622fb54a8d0  build/rev1.1.1/final/drava_trg.def
b92ee3cfabebd8bca8e464a352a3ad416f69785d4657aa2102d3c29d2179f088  build/rev1.1.1/final/drava_trg.gds
