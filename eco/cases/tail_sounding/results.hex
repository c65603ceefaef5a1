1525624c
91656192
