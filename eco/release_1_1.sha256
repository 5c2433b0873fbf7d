312565f2b968a4525827234216a1de8093cfe460824bc6892b9f812cfaa62cc0  11_final.def
