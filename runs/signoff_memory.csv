name,jobs,peak_gb,run,note
dmsc_lowpower,4,11.8,25,measured over the whole process tree with the DRC decks by make signoff (32 min)
dmsc_spare,4,11.9,25,measured over the whole process tree with the DRC decks by make signoff (34 min); 11.6 GB run alone in run 24
dmsc,4,12.6,25,measured over the whole process tree with the DRC decks by make signoff (31 min)
dmsc_eco1,4,13.3,25,measured over the whole process tree with the DRC decks by make signoff (33 min)
dmsc_compact,4,11.1,25,measured over the whole process tree with the DRC decks by make signoff (31 min)
dmsc_fast,4,11.8,25,measured over the whole process tree with the DRC decks by make signoff (31 min)
dmsc_metal,4,11.9,26,"sampled over the whole process tree every 3 s, DRC decks included, in run 26's first whole sign-off (31 min)"
