
# Settings of the 1.25 GHz grade, read after the release's own
