# views of release 1.1, from the ECO database
