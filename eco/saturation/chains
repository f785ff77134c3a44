# Scan chain lengths after the saturation ECO, written by eco/saturation/generate_patch.py
chain 0: 658
chain 1: 659
chain 2: 660
chain 3: 659
chain 4: 658
chain 5: 659
chain 6: 658
chain 7: 660
chain 8: 101
