# Lane partition ECO

# Not used until the first ECO on the placed partition.
