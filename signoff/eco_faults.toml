# faults in the logic that release 1.1 adds
