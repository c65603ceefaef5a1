0100
