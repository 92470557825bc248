# Supply pins of the cells that this step added
global_connect
