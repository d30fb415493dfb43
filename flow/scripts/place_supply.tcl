# Buffers that placement repair inserts have no supply connections yet.
global_connect
