# buffers from placement on the supply nets
global_connect
