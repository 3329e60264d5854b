# Supply pins of the cells that the steps since the power grid added: spares, the scan enable
# tree and repair buffers
global_connect
