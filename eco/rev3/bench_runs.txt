+test=heaplog +seed=4
