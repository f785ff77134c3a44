# Scan chain lengths after the drill, which keeps the base's chains
chain 0: 658
chain 1: 658
chain 2: 658
chain 3: 658
chain 4: 658
chain 5: 658
chain 6: 658
chain 7: 659
chain 8: 100
