layout of the base
