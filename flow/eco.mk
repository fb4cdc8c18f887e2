# ECO stages of release 1.1
