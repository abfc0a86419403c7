# Supply pins of cells added since the power grid
# ORFS connects them only in its final report, so placement does it after each
# step that adds buffers.
global_connect
