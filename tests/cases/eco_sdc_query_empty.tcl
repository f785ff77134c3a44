# ECO patch that retires the register status_ack under a spare's name and
# leaves out the rename that gives its replacement the register's name
eco_use spare_c05_flop_0
eco_rename {status_ack$_DFF_PN0_} spare_c05_flop_0_retired
