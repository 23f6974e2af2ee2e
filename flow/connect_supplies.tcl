# Cells added by repair, the tree and legalization join VDD and VSS here,
# since the flow connects them only in its final report.
global_connect
