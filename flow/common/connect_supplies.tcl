# Repair and placement add buffers after the grid was built, so their
# supply pins are joined here before the database is written.
global_connect
