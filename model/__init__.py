"""Elgafar-LPM reference model"""
