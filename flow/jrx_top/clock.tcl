# Top clock trees

# Not used until the clock tree stage is built.
