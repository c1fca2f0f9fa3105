1118debd44e8abe4470c721e8c86b9988137adbaeb2f94becf7f78bf879af33e  build/rev1.1/layout/drava_trg.def
51e2c2509346572de58391f21984875d3751b714366e9e91d469bb6186ed568a  build/rev1.1/layout/drava_trg.gds
