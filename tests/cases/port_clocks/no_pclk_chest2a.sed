# Bad input for the port clock script. chest2a's netlist loses its APB clock
# port, so the script must stop before it measures anything.
/^module chest2a /,/;$/{/^ *pclk,$/d}
/^ *input pclk;$/d
