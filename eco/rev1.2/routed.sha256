07accf2337ad7754356f5065a0ac515e74d8926ded80bc0b64e4b118c633159c  build/rev1.2/final/drava_trg.def
7ec31ff87a4afa9a40084d4fa613acac25422480b13b84022202ff9e00e66ed8  build/rev1.2/final/drava_trg.gds
