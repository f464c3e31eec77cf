# laypnr matches the signals of a netlist dump, which are nets, to their pins only with -nets
read_vcd -nets -scope $activity_scope $activity_file
