# Scan chain lengths after the drill, which keeps the base's chains
# Written by scripts/drill_patch.tcl from build/flow/hatysa_eq/logs/place.log
chain 0: 664
chain 1: 665
chain 2: 665
chain 3: 665
chain 4: 665
chain 5: 665
chain 6: 665
chain 7: 665
chain 8: 101
