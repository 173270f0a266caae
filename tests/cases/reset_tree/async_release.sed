# The tree's source taken from the synchronizer's asynchronous output again
s/assign release_n = root_reset_n & released;/assign release_n = core_reset_n \& released;/
