name,jobs,peak_gb,run,note
dmsc_lowpower,4,12,,estimate from run 22 where four sign-offs in their DRC left 0.4 of 47 GB
dmsc_spare,4,11.6,24,measured over the whole process tree with the DRC decks while run alone (36 min)
dmsc,4,12,,estimate from run 22 where four sign-offs in their DRC left 0.4 of 47 GB
dmsc_eco1,4,12,,estimate from run 22 where four sign-offs in their DRC left 0.4 of 47 GB
dmsc_compact,4,12,,estimate from run 22 where four sign-offs in their DRC left 0.4 of 47 GB
dmsc_fast,4,12,,estimate from run 22 where four sign-offs in their DRC left 0.4 of 47 GB
