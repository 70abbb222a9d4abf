94c988512e247af7361e023391c07096  build/rx_channel/final.def
fa7fb337b47fa60808288738e27221ad  build/slowtime/final.def
