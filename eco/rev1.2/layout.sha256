6df4e846e35ed2cd3f87840b053fd0cc057a4be22664c7c97e1e036961c973db  build/rev1.2/eco_slew/drava_trg.def
aeb805c0a23ebccf624a7fc012d4816414ce678f8ace25dcceed66390436d2d6  build/rev1.2/eco_slew/drava_trg.gds
