# Bad input for the port clock script. The top's netlist loses its APB clock
# port, so the script must stop before it measures anything.
/^module chest /,/;$/{/^ *pclk,$/d}
/^ *input pclk;$/d
