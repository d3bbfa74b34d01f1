# Lane partition clock tree

# Not used until the clock tree stage is built.
