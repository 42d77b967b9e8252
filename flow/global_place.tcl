# port buffers from global placement join the supply nets
global_connect
