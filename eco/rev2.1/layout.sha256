af77b61541ff2aba7a5c709137af12e41aa960b5cca38754a18a412207a7c203  build/rev2.1/layout/drava_trg.def
a251a50386a3c671fc3ae90348a2be058c7cf082bd27fd0fa7f536136421d1f3  build/rev2.1/layout/drava_trg.gds
