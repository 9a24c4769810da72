# Spares that changes on this base use: cluster, cell, master
#
# Release 1.5 is a new base, and no change has used a spare on it yet.
