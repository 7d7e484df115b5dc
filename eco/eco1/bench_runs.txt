+test=mixed
