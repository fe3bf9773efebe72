name,jobs,peak_gb,run,note
dmsc_lowpower,4,11.8,30,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
dmsc_spare,4,12.7,30,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
dmsc,4,13.0,30,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
dmsc_eco1,4,13.9,30,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
dmsc_compact,4,11.8,30,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
dmsc_fast,4,11.9,30,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
dmsc_metal,4,12.6,30,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
