7ec5fa8176e70144e59d4da2ffa71248bb123e9c4befec9b294c9938e9d283ba  build/rev2.0/final/drava_trg.def
73b783068ec87e3313d0a1b87bb11f013ed50a1995124fbbabae4c4b97dc9092  build/rev2.0/final/drava_trg.gds
