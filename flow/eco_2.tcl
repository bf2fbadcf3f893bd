# SECOND ROUND
# The first round's repairs are judged only once they are routed and extracted, and their new wires can
# move the ends beside them by a few ps (run r47: a scan link at -1.9 ps at FF after the first round).
# This round repairs what the first one left, on its database and parasitics, and changes nothing where
# nothing misses.
set eco_from eco
set eco_stage eco_2
source flow/eco.tcl
