# One counter bit of the patched synthesis takes another register's output,
# which no logic of its own cone can give
/gen_counter\[2\]\.gen_register\.value\[7\]\$_DFF_PN0_ /,/);/ s/\.D([^)]*)/.D(_2124_)/
