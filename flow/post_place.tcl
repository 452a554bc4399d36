# Supply pins of the repair buffers
global_connect
