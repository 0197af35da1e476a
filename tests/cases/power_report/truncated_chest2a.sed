# Bad input for the power report of chest2a, whose instances.tsv is shorter
# than the others: the list is cut after 5,000 lines.
5000q
