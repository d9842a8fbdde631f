# Reference model of the Moldavite-BCH decoder
