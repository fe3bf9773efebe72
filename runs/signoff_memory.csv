name,jobs,peak_gb,run,note
dmsc_lowpower,4,11.6,27,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
dmsc_spare,4,11.5,27,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
dmsc,4,13.3,27,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
dmsc_eco1,4,13.4,27,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
dmsc_compact,4,10.9,27,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
dmsc_fast,4,11.5,27,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
dmsc_metal,4,12.9,27,"measured over the whole process tree with the DRC decks by make signoff, seven sign-offs"
