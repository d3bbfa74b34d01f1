# Top ECO

# Not used until the first ECO on the placed top.
