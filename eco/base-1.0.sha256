a6eebd1ede2dcfe9287c2eedbf59ad85fc64e2fc3a51aea8792ab9ffcae59673  build/final/drava_trg.def
80d43beba029a5b77ba03dc8469611bb6b6b35cf248875ffbd36ae89e49c8361  build/final/drava_trg.gds
