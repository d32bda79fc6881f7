# Buffers that placement repair added join the supply nets before the database is written.
global_connect
