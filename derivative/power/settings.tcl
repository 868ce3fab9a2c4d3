# Settings of release 2.2, read after release 2.0's
