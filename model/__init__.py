"""Reference model of the SYN-flood admission unit."""
