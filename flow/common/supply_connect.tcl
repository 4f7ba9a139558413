# Buffers from repair have no supply connection until this point.
global_connect
