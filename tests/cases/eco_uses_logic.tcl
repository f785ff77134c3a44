# ECO patch that takes a logic gate of the block for a spare
eco_use _21930_
