# The kit's clock gates with no condition on their CLK to GCLK fall arc
{
    if (fall && $0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$/) sub(/when.*/, "")
    fall = ($0 ~ /timing_type : combinational_fall;/)
    print
}
