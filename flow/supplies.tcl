# Supply pins of the cells that placement added: repair buffers and scan gates
global_connect
