# Scan chain lengths after the drill, which keeps the base's chains
# Written by scripts/drill_patch.tcl from build/flow/hatysa_eq/logs/place.log
chain 0: 662
chain 1: 663
chain 2: 663
chain 3: 663
chain 4: 662
chain 5: 663
chain 6: 663
chain 7: 663
chain 8: 104
